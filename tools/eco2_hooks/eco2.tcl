# The metal-only change's edits: every cell still legal and on the grid. The changed nets are routed in the next
# session, so routing is checked there and on the final layout.
check_run -allow {STA-9719 STA-1122 STA-1556 STA-9764 ANT-9700 DRT-9890} {placement power_grid}
