# Give quad_valid alone a setup budget 2 ps later than the written one
{ print }
/^set_input_delay .* -max .*\[get_ports \{quad_valid / {
  for (field = 1; field < NF; field++) {
    if ($field == "-max") {
      value = $(field + 1)
    }
  }
  printf "set_input_delay -clock core_clk -max %.4f [get_ports quad_valid]\n", value + 2
}
