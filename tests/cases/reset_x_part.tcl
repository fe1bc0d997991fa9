# The output buffer of link_valid left without input, so that the port stays unknown
set net [[[ord::get_db_block] findBTerm link_valid] getNet]
set buffer [[$net getFirstOutput] getInst]
foreach iterm [$buffer getITerms] {
  if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
    $iterm disconnect
  }
}
puts "reset_x_part: [$buffer getName] has no input"
