# Clock tree with register aims

# Build the clock trees, taking a latency set on a register's clock pin as an aim
# The router's tree builder builds such a latency as skew and then removes
# it, so the flow names the aims by plain set_clock_latency on pins and calls
# this proc by its project name.
proc build_clock_tree {args} {
  clock_tree_synthesis {*}$args -latency_as_skew
}
