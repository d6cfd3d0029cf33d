/^ *\$scope/ { depth++; if ($3 == "dut") dut_depth = depth }
/^ *\$upscope/ { if (depth == dut_depth) dut_depth = 0; depth--; print; next }
/^ *\$var/ && dut_depth && depth > dut_depth { next }
{ print }
