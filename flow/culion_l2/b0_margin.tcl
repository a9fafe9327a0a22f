# Margin for the B0 metal change
# B0's demand-first change puts a spare AOI22 between the wake scheduler's
# registers and its arbiter, and three spare gates between the banks' wake
# lines and the spare flops that hold demand_pending. The ECO stage's setup
# repairs keep B0_QUEUE_MARGIN ps in hand on the first and B0_WAKE_MARGIN ps
# on the second, so that the spare gates fit there. Without it the B0 top
# missed setup by 90 ps in the B0 stage's timing, with 120 ps by 20 ps. The
# bounds live in this session only; the constraints and sign-off keep the
# clock period.
set period [get_property [get_clocks clk] period]
set scheduler_inputs [get_cells {u_wake_sched.request_q* u_wake_sched.class_q* u_wake_sched.grant_held* u_wake_sched.wake_grant*}]
set_max_delay [expr {$period - $::env(B0_QUEUE_MARGIN)}] -from $scheduler_inputs -to [get_cells u_wake_sched.*]
set_max_delay [expr {$period - $::env(B0_WAKE_MARGIN)}] -from [get_cells u_bank*] \
  -to [get_cells {u_wake_sched.request_q* u_wake_sched.class_q*}]
