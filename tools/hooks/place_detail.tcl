# The run's end checks that hold on a legal placement with ideal clocks. Hold, slew and pulse width wait for the
# clock trees, and setup is reported by the flow, not required here.
check_run {placement power_grid clocked timed}
