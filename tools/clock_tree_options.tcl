# The router's tree builder trades skew for timing unless its skew is bounded
set tree_options [list -max_skew $clock_max_skew]
