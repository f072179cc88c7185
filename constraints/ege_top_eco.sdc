# ege_top, mode func, flow only: the constraints that the top's routed ECO repairs to. They are the
# top's own, with one change: the hold budgets of grad_valid are 10 ps shorter. Timed flat with the
# partitions' netlists, whose registers move the mean clock arrival, grad_valid[2] read 7.8 ps less
# hold slack at the fast corner than at the top alone in release_12 (+7.09 ps at the top against
# -0.70 ps flat, shift mode), while its setup slack was over 200 ps. Sign-off reads the top's own
# constraints.
source constraints/ege_top_func.sdc
set_input_delay {*}[at_mean_arrival core_clk] -min -10 [get_ports {grad_valid[*]}]
