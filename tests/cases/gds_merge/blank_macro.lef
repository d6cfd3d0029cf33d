VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO blank_macro
  CLASS CORE ;
  ORIGIN 0 0 ;
  FOREIGN blank_macro ;
  SIZE 1.38 BY 2.72 ;
  SYMMETRY X Y R90 ;
  SITE unithd ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER li1 ;
        RECT 0.1 1.0 0.4 1.4 ;
    END
  END A
END blank_macro

END LIBRARY
