# A legal, fully routed layout with no marker left by the router's own check. Timing is judged on the extracted
# layout by the ECO stage and sign-off. The antenna check notes that the kit's LEF has no antenna rules (ANT-9700),
# and unread inputs pass for unconstrained endpoints (STA-9764), which the flow checks itself.
# The router notes that it does not apply the LEF's density rules (DRT-9890), which sign-off's deck checks.
check_run -allow {STA-9764 ANT-9700 DRT-9890} {placement power_grid routed route_violations antennas}
