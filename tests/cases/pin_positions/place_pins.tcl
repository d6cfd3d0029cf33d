# Places the pins of the floorplan DEF (PIN_CASE_DEF) from the pin position file PIN_CASE_FILE,
# as the floorplan stage or the detailed placement does; make pin-positions-case runs it on the committed file and on a
# copy without one pin.
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(PIN_CASE_DEF)
set pin_positions_file $::env(PIN_CASE_FILE)
set pin_step placement
source flow/pins.tcl
