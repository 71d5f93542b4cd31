# Cell models for zero-delay simulation

# Drop timing blocks
/^[ \t]*specify/ {
  in_specify = 1
  next
}
in_specify {
  if ($0 ~ /endspecify/)
    in_specify = 0
  next
}

# Mark cells that hold state
/^module / {
  sequential = 0
}
/^[ \t]*ihp_(dff|latch)/ {
  sequential = 1
}

# Delay stored outputs
# A flop behind a clock gate sees its clock a few delta cycles late, so every stored output is given
# 100 ps to keep the flop from sampling a neighbour that has already changed in the same edge.
sequential && /^[ \t]*(buf|not) \(Q(_N)?,/ {
  sub(/\(Q/, "#0.1 (Q")
}

# Drive the timing-check copies of the inputs
/^[ \t]*wire delayed_/ {
  print
  names = $0
  gsub(/wire|;|[ \t]/, "", names)
  count = split(names, list, ",")
  for (i = 1; i <= count; i++)
    printf "\tassign %s = %s;\n", list[i], substr(list[i], 9)
  next
}

{
  print
}
