# buffers added by repair and scan after the grid have loose supply pins
global_connect

# global_connect skips dont-touch cells, such as the metal-configurable ties, so their supply pins are tied here as the special connections it would make
set block [ord::get_db_block]
set tied 0
foreach inst [$block getInsts] {
  foreach supply {VDD VSS} {
    set iterm [$inst findITerm $supply]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm connect [$block findNet $supply]
      $iterm setSpecial
      $inst setDoNotTouch $held
      incr tied
    }
  }
}
puts "supplies: $tied pins of dont-touch cells tied"
