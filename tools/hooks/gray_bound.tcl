# A report on a saved database: nothing is changed, so no end check applies. The timer takes the unread input
# h2d_req_opcode for an unconstrained endpoint (STA-9764), which sign-off lists as unread.
check_run -allow {STA-9764} {}
