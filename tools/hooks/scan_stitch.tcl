# Once the chains are stitched every endpoint is timed; cells are not yet legal.
check_run {clocked timed}
