# Cut the rows out of each keep-out box {x1 y1 x2 y2} in DBU. The global placer
# fills any row left under a blockage, and the legalizer then cannot reach out.
proc cut_rows_at {keepouts} {
  global site_width
  set block [ord::get_db_block]
  set site_dbu [ord::microns_to_dbu $site_width]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set whole [list [$box xMin] [$box xMax]]
    set pieces [list $whole]
    foreach keepout $keepouts {
      lassign $keepout x1 y1 x2 y2
      if {[$box yMax] <= $y1 || [$box yMin] >= $y2} {
        continue
      }
      set cut {}
      foreach piece $pieces {
        lassign $piece a b
        if {$b <= $x1 || $a >= $x2} {
          lappend cut $piece
          continue
        }
        if {$a < $x1} {
          lappend cut [list $a $x1]
        }
        if {$b > $x2} {
          lappend cut [list $x2 $b]
        }
      }
      set pieces $cut
    }
    if {$pieces eq [list $whole]} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set origin [$box xMin]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
      lassign $piece a b
      set start [expr {$origin + $site_dbu * int(ceil(double($a - $origin) / $site_dbu))}]
      set sites [expr {($b - $start) / $site_dbu}]
      if {$sites > 0} {
        odb::dbRow_create $block ${name}_$index $site $start $y $orient HORIZONTAL $sites $site_dbu
        incr index
      }
    }
  }
}
