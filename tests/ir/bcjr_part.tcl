# bcjr_part drop run settings

set limits_file signoff/bcjr_part.limits.toml
set judged_modes {shift}
set activity_clocks {shift clk func clk}
set quiet_ports {}

# Sign-off feeds a partition over its block pins on their top layer, which
# are the M6 straps, so the solver takes the same pins as sources.
set source_model pins

# The SRAM enables that scan_en holds off in shift
set sram_enables {ren_in wen_in}
