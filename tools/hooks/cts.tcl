# The trees are built and setup and hold repaired; hold is judged again on the routes. The flow checks the
# constraints itself, since the timer takes unread inputs for unconstrained endpoints behind the trees (STA-9764).
# Both corners' libraries are read into one session, each scene timing with its own, so the fast cells are met
# twice (STA-9719), and the fast RVT XOR and XNOR cells' extra non-unate arcs are passed by (STA-1122), which
# leaves their unate arcs timed. Reports that name no scene read the first, the slow one (STA-1556). The
# constraints are read a second time once the trees stand, so each port delay of the first reading is replaced
# (STA-9738).
check_run -allow {STA-9719 STA-1122 STA-1556 STA-9738 STA-9764} {placement power_grid clocked}
