source constraints/dcoh.sdc
source constraints/compact/spares.sdc
