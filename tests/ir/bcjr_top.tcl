# bcjr_top drop run settings

set limits_file signoff/bcjr_top.limits.toml
set judged_modes {func shift}
set activity_clocks {shift shift_clk_a func clk_core}
# The tester holds both resets high while it shifts.
set quiet_ports {rst_core_n rst_fabric_n}

# bumps
set source_model bumps
set bumps_file signoff/bcjr_top.bumps.toml
source flow/bcjr_top/bumps.tcl
