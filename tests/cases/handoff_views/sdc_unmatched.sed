# second file
1i source /dev/null
# reference pin that the netlist lacks
0,/-reference_pin \[get_pins {\([^}]*\)}\]/s//-reference_pin [get_pins {\1_lost}]/
# pattern that matches no port
s/\[get_ports ring_in\*\]/[get_ports ring_inbound*]/
