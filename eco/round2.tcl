# Round 2 at 11.851 ns: repeater chains and slew on the extracted wires

# Round 1's repair_design stopped at once with RSZ-0074 on the global routes of the repaired base, and the
# repair at global routing reads slews lower than the extraction anyway. This round gives the far loads of
# long buffer chains on the paths under the setup margin at 11.851 ns repeaters of their own
# (flow/scripts/repair_chains.tcl), then resizes the drivers of every pin over 0.45 ns at ss on the round's
# extraction, a step at a time, and buffers the nets still over (flow/scripts/repair_slew.tcl): the base's
# second pass without its hold repair, which round 1 makes. It runs on the SPEF alone (ECO84_SPEF_ROUNDS in
# flow/flow.mk), which insert_buffer needs.
set round2_scripts [file join [file dirname [file normalize [info script]]] .. flow scripts]
eco_read_spef $::spef_before
set ::eco_spef_read 1
# Chains are moved only on paths under 0.15 ns at 11.851 ns, not under the flow's 0.5 ns margin: on run
# P's base, after round 1, the flow's margin moved 102 loads onto 224 new repeaters, most of them in the
# microcode ROM and lane 0, and the round's routing stalled (1,707 violations, still 525 after 14
# iterations of up to 15 minutes each, on about one thread). Under 0.15 ns it moves 14 loads in its first
# step; the stage's report times the new nets on the extraction after routing, and round 3 takes the
# endpoints still short.
set ::env(ECO_CHAIN_MARGIN) 0.15
source [file join $round2_scripts repair_chains.tcl]
source [file join $round2_scripts repair_slew.tcl]
