source constraints/capture.sdc
source constraints/compact/spares.sdc
