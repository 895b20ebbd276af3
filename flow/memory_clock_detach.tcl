# Memory clock pins

# Take every memory's clock pin off the clock net before the tree is built.
# The tree builder would balance the memories with the registers, and they
# must run early. The pins wait on clk_memory for their own branch.
set block [ord::get_db_block]
set memory_net [odb::dbNet_create $block clk_memory]
$memory_net setSigType CLOCK
set detached 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
  set pin [$inst findITerm A_CLK]
  $pin disconnect
  $pin connect $memory_net
  incr detached
}
puts "Memory clock: $detached clock pins detached for their own branch"
