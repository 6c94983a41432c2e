# The final layout: legal, routed without a marker, setup and hold repaired on extracted parasitics. The messages
# allowed are those of the clock tree stage, where they are explained, and the antenna check's note that the kit's
# LEF has no antenna rules (ANT-9700).
# The router notes that it does not apply the LEF's density rules (DRT-9890), which sign-off's deck checks.
check_run -allow {STA-9719 STA-1122 STA-1556 STA-9764 ANT-9700 DRT-9890} {placement power_grid routed route_violations antennas}
