read_db $::env(GOOD_DB)
set block [ord::get_db_block]

# BREAK ONE CHAIN
# The first scan flop takes its own QN on SI again, as it did before stitching.
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} break
}
set scan_input [$inst findITerm SI]
$scan_input disconnect
$scan_input connect [[$inst findITerm QN] getNet]
puts "SI of [$inst getName] tied to its own QN"

write_db $::env(BAD_DB)
