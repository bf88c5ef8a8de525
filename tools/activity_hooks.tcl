# ACTIVITY
# The simulator dumps the block's nets, not its cell pins, so each net's activity is given to every pin on it.
proc read_net_activity {vcd scope} {
  read_vcd -nets -scope $scope $vcd
}
