# NET NAMES
# A net with the same name as an instance is read back from SPEF wrongly: the
# instance's pins on other nets stay without parasitics. On top-37 the 5,348
# request-lane nets had their repeaters' names, and every lane repeater's
# input was left unannotated, which hid up to 30 ps of the request hops. Such
# nets get a suffix before extraction.
proc rename_instance_named_nets {} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new ${name}_net
    if {[$block findNet $new] ne "NULL"} {
      error "net names: $new exists already"
    }
    $net rename $new
    incr count
  }
  return $count
}
