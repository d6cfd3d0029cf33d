0,/_copy1  (\.GATE([^)]*)/s//_copy1  (.GATE(scan_en)/
