# Round 2 at 11.851 ns: slew on the extracted wires, by resizing and then buffering

# Round 1's repair_design stopped at once with RSZ-0074 on the global routes of the repaired base, and the
# repair at global routing reads slews lower than the extraction anyway. This round resizes the drivers of
# every pin over 0.45 ns at ss on the round's extraction, a step at a time, up to three steps, and buffers
# the nets still over; the same script is the second pass of the base's routed repair stage. It runs on
# the SPEF alone (ECO84_SPEF_ROUNDS in flow/flow.mk), which insert_buffer needs.
source [file join [file dirname [file normalize [info script]]] .. flow scripts repair_slew.tcl]
