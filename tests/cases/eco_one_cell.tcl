# One resize and one inserted buffer in the pose formatter, for make eco-proof

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match u_formatter/* [$inst getName]] && [[$inst getMaster] getName] eq "sky130_fd_sc_hd__nand2_1"} {
    set driver $inst
    break
  }
}
puts "eco proof: [$driver getName] resized to nand2_2"
$driver swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__nand2_2]

# The buffer goes on the net that the resized gate drives
set net [[$driver findITerm Y] getNet]
puts "eco proof: buffer on [$net getName]"
insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__buf_2 -buffer_name eco_proof_buffer \
  -net_name eco_proof_net
