# The trial builds trees only; hold and setup are reported, not repaired.
check_run {placement clocked}
