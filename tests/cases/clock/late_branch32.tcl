# A late pclk32 branch: five delay cells between the pclk32 port and the
# clock gate of its branch, ahead of the rate mux, which put every register
# of the core tree well over the insertion budget at 32 GT/s while the pclk64
# branch is unchanged.
set pin u_clocking/u_branch32/u_gate/u_cell/CLK
if {[llength [get_pins $pin]] != 1} {
  error "No clock gate of the pclk32 branch at $pin"
}
# The flow keeps the gate from sizing; the case frees it for the insertion.
unset_dont_touch [get_cells u_clocking/u_branch32/u_gate/u_cell]
unset_dont_touch [get_nets -of_objects [get_pins $pin]]
for {set step 0} {$step < 5} {incr step} {
  insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [get_pins $pin] \
    -buffer_name late_branch32_$step -net_name late_branch32_$step
}
puts "Delayed the pclk32 branch at $pin"
