# Slice 2 clocked late: eight buffers are put in series between the top's
# clock net and the clock pin of u_slice2, about 150 ps at SS, so the skew
# across slices must fail the clock tree check.
set slice_pin [get_pins u_slice2/clk_core]
set top_net [get_nets -of_objects $slice_pin]
disconnect_pin $top_net $slice_pin
set net $top_net
for {set stage 0} {$stage < 8} {incr stage} {
  set buffer [make_instance late_clock_buffer_$stage BUFx2_ASAP7_75t_R]
  connect_pin $net late_clock_buffer_$stage/A
  set net [make_net late_clock_net_$stage]
  connect_pin $net late_clock_buffer_$stage/Y
}
connect_pin $net $slice_pin
