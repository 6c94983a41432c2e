# The run's end checks that hold before legalisation and before the chains exist, which leave the scan inputs and
# outputs untimed.
check_run {clocked}
