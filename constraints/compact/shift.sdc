source constraints/shift.sdc
source constraints/compact/spares.sdc
