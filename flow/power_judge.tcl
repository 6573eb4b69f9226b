# ============================================================================
# power_judge.tcl : stage database copy for a power estimate
# ============================================================================

read_db $::env(JUDGE_IN)
set block [ord::get_db_block]

# insert_buffer and the SRAM clock buffers give a net its instance's name,
# which the netlist readers reject; the closed top's ECO renames them so
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "power judge: $renamed nets renamed"

write_db $::env(JUDGE_OUT)
