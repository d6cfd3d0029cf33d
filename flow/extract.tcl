source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(EXTRACT_DEF)

# VIA RESISTANCE
# The technology LEF gives the cuts no resistance. Each takes the value of the kit's Magic
# technology file (extraction section), in ohms a cut.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF).partial
file rename -force $::env(EXTRACT_SPEF).partial $::env(EXTRACT_SPEF)
