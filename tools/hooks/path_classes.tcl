# A report on a saved database: nothing is changed, so no end check applies.
check_run {}
