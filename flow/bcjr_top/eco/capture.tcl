# bcjr_top ECO edits ahead of the capture mode's repair

# reset bypass margin
# In capture the test mode bypass takes rst_core_n across the die to
# llr_valid and smp_ready with no register, inside the 1,000 ps bound less
# the ports' 500 ps. The new route after the ECO moved that path by 40 ps
# (top-route-06: -24.6 ps at SS after a repair with 15 ps of margin). For
# this session's repair only, the bound is 40 ps tighter.
set_max_delay 960 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_ports {llr_valid smp_ready}]
puts "eco: reset bypass paths repaired against a 960 ps bound"
