# The router's session of the metal-only change: its changed nets routed without a marker. The session reads no
# timing, which the global router reports.
check_run -allow {DRT-9890 GRT-0300 GRT-0301} {routed route_violations}
