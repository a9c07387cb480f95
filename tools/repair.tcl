# hold repair of the ECO stage
# laypnr's hold repair keeps slack in hand at every end near its margin. on the routed database of release 1.0 it
# put in 1,361 hold delays to mend 10 ends, and with -hold_missed_only, which leaves the ends that meet the margin
# alone, 6 delays and 4 resized cells.
proc repair_failing_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
