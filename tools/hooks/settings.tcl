# The router's tree builder spends skew on timing unless it is bounded.
set cts_extra_args [list -max_skew $cts_max_skew]
