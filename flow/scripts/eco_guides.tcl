# Nets whose guides no longer reach their pins
#
# eco_guides::stale returns every non-special net of two or more pins with a
# pin whose box meets none of the net's guides, as {net iterm} pairs: the net
# and its first pin off the guides (or its first iterm when only a port is
# off them). In run eco-reroute the first ECO pass saved no new guides for
# the cells that the detailed placer moved after repair, and on its database
# this lists 211 nets; on the routing stage's database it lists none. eco.tcl
# checks the guides after its global routing and before it writes the
# edited database, and eco_route.tcl before it routes.
namespace eval eco_guides {}

proc eco_guides::boxes_meet {a b} {
  expr {[$a xMin] <= [$b xMax] && [$b xMin] <= [$a xMax] && [$a yMin] <= [$b yMax] && [$b yMin] <= [$a yMax]}
}

# A list of {net iterm} pairs, one for each stale net: the first pin of the
# net that no guide meets (an iterm, or "" when only a port is off its guides)
proc eco_guides::stale {block} {
  set result {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    if {[llength $iterms] + [llength $bterms] < 2} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [$guide getBox]
    }
    set off ""
    foreach term [concat $iterms $bterms] {
      set box [$term getBBox]
      set met 0
      foreach guide $guides {
        if {[boxes_meet $box $guide]} {
          set met 1
          break
        }
      }
      if {!$met} {
        set off $term
        break
      }
    }
    if {$off eq ""} {
      continue
    }
    if {[string match "*dbBTerm*" $off]} {
      lappend result [list $net [lindex $iterms 0]]
    } else {
      lappend result [list $net $off]
    }
  }
  return $result
}

# The stale nets' pins and guides, for the log
proc eco_guides::describe {stale} {
  foreach entry [lrange $stale 0 19] {
    lassign $entry net iterm
    puts "eco_guides: net [$net getName], [llength [$net getITerms]] pins, [llength [$net getGuides]] guides"
    foreach term [$net getITerms] {
      set box [$term getBBox]
      set inst [$term getInst]
      puts [format "eco_guides:   pin %s/%s (%s) at %d %d" [$inst getName] [[$term getMTerm] getName] \
        [[$inst getMaster] getName] [$box xMin] [$box yMin]]
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      puts [format "eco_guides:   guide %s %d %d %d %d" [[$guide getLayer] getName] [$box xMin] [$box yMin] \
        [$box xMax] [$box yMax]]
    }
  }
}
