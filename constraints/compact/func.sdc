source constraints/func.sdc
source constraints/compact/spares.sdc
