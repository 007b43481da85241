# Timing-driven placement may pull a synchronizer's first stage towards its
# asynchronous source, far from the second stage, which spends the settling
# time on wire. The first stage and the cells between the stages are moved
# onto the second stage, and legalization puts them next to it.

set moved 0
foreach flop [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$flop getMaster] getName]] || ![string match $sync_first_stage [$flop getName]]} {
    continue
  }
  set path [synchronizer_path $flop]
  if {$path eq {}} {
    error "synchronizers: no second stage found for [$flop getName]"
  }
  lassign [[lindex $path end] getLocation] x y
  foreach inst [concat [list $flop] [lrange $path 0 end-1]] {
    $inst setLocation $x $y
  }
  incr moved
}
puts "synchronizers: $moved first stages moved onto their second stage"
