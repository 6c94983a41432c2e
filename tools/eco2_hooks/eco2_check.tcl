# The metal-only change's final layout: legal and routed without a marker. The messages allowed are those of ECO 1's
# stage, for the same libraries and checks.
check_run -allow {STA-9719 STA-1122 STA-1556 STA-9764 ANT-9700 DRT-9890} {placement power_grid routed route_violations antennas}
