# Clock arrivals from the router's own commands, for the layout scripts

# Corner -> clock pin of each register or macro -> mean of early and late arrival
proc register_clock_arrivals {clock} {
  return [::clock_arrival::sinks $clock]
}

proc mean_register_arrival {clock corner} {
  return [mean_clock_arrival $clock $corner]
}
