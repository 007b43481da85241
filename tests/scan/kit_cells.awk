# Cell models of one threshold flavor from the kit's RVT files.
# Every copy drops the clock gates, whose model comes from the testbench
# models instead. Only the RVT copy keeps the primitives, each once,
# because the kit repeats them in several files.

/^primitive / {
  name = $2
  sub(/[ (].*/, "", name)
  skipping = (flavor != "R" || (name in primitives))
  primitives[name] = 1
}

/^module ICG/ { skipping = 1 }

!skipping {
  if (flavor != "R") gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" flavor)
  print
}

/^endprimitive/ || /^endmodule/ { skipping = 0 }
