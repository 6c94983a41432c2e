# Views written from the final database, which is not changed.
check_run -allow {STA-9764 ANT-9700} {}
