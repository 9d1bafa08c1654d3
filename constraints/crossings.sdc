# START HANDSHAKE
# Each handshake level crosses between the unrelated clocks through a two-flop synchroniser. The bound of one core
# period keeps the first stage close to its source, and hold across the crossing has no meaning.
# The core lowers its active and acknowledge levels one core cycle after it raises its reset level, and the fabric
# side must see that order whatever its first stages resolve to. A bound of half a core period on these three paths
# keeps their arrivals less than half a period apart, so the order survives the crossing.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_pins u_job_ctrl.u_sync_start.first_stage_reg/D]
set_max_delay 500 -ignore_clock_latency -from [get_clocks clk] -to [get_pins u_ahb_regs.u_sync_*.first_stage_reg/D]
set_false_path -hold -from [get_clocks hclk] -to [get_pins u_job_ctrl.u_sync_start.first_stage_reg/D]
set_false_path -hold -from [get_clocks clk] -to [get_pins u_ahb_regs.u_sync_*.first_stage_reg/D]

# JOB SETTINGS
# SCALARS may change on the fabric edge that raises the start request, and the core copies it two core cycles after
# the request reaches the first synchroniser stage. A bound of one core period leaves a cycle in hand.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_pins u_job_ctrl.num_scalars*_reg/D]
set_false_path -hold -from [get_clocks hclk] -to [get_pins u_job_ctrl.num_scalars*_reg/D]

# STATUS AND COUNTERS
# The error bits and counters change only at a job start and while the job runs, and a core reset leaves them alone.
# The read data takes them only while BUSY is clear, two fabric cycles or more after the active level fell. A bound
# of two core periods stays well inside that.
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk] -to [get_pins ahb_hrdata*_reg/D]
set_false_path -hold -from [get_clocks clk] -to [get_pins ahb_hrdata*_reg/D]
