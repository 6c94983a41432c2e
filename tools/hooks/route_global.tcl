# Global routes with timing repaired on their parasitics; the routes are judged by the router itself, which stops
# at overflow. The messages allowed are those of the clock tree stage, where they are explained, and the antenna
# check's note that the kit's LEF has no antenna rules (ANT-9700).
check_run -allow {STA-9719 STA-1122 STA-1556 STA-9764 ANT-9700} {placement power_grid clocked}
