# READ
foreach lef $env(REPORT_LEFS) {
  read_lef $lef
}
foreach lib $env(REPORT_LIBERTY) {
  read_liberty $lib
}
read_def $env(REPORT_DEF)
read_spef $env(REPORT_SPEF)
read_sdc $env(REPORT_SDC)
set_propagated_clock [all_clocks]

# REPORT
# One line for each slice's reset pin: the bound that the timer applies to the
# path from the port. The required time adds the slice view's setup time on the
# pin, which is negative (0.695 ns at u_slice0).
puts "constraints $env(REPORT_SDC)"
foreach pin [get_pins u_slice*/rst_core_n] {
  report_checks -from [get_ports rst_core_n] -to $pin -format end -digits 3
}
