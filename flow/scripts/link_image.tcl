# Picture of the final link: SRAMs, cell density and the clock trees, without routing

if {![ord::openroad_gui_compiled]} {
  error "link image: this OpenROAD has no GUI, so save_image cannot draw"
}

set odb $::env(IQR_IMAGE_ODB)
set image [file normalize $::env(IQR_IMAGE)]
file delete $image
read_db $odb
set block [ord::get_db_block]

# The walk from a clock port passes every cell whose connected outputs all drive clock nets
# (buffers, inverters, clock gates and the dummy loads CTS leaves without an output), and stops
# at flops and SRAMs.
proc clock_tree {block port} {
  set nets [dict create]
  set cells [dict create]
  set pin [$block findBTerm $port]
  if {$pin eq "NULL"} {
    error "link image: the database has no $port port"
  }
  set todo [list [$pin getNet]]
  while {[llength $todo] > 0} {
    set todo [lassign $todo net]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] 1
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {![$sink isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      set outputs {}
      foreach iterm [$inst getITerms] {
        set output [$iterm getNet]
        if {![$iterm isOutputSignal] || $output eq "NULL"} {
          continue
        }
        if {[$output getSigType] ne "CLOCK"} {
          set outputs NONE
          break
        }
        lappend outputs $output
      }
      if {$outputs ne "NONE"} {
        dict set cells [$inst getName] 1
        lappend todo {*}$outputs
      }
    }
  }
  return [list $nets $cells]
}

lassign [clock_tree $block clk] clk_nets clk_cells
lassign [clock_tree $block ring_clk] ring_nets ring_cells
puts "link image: clk tree [dict size $clk_cells] cells on [dict size $clk_nets] nets,\
  ring_clk tree [dict size $ring_cells] cells on [dict size $ring_nets] nets"

# Frame in microns, with a strip below the die for the caption and one on the right for the
# density scale
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set area [list [expr {$die_left - 2}] [expr {$die_bottom - 10}] [expr {$die_right + 14}] \
  [expr {$die_top + 2}]]

# Highlight groups 3 and 2 are magenta and cyan. Magenta is not in the heat map's colour
# scale, so the clk tree stays visible over dense placement.
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Labels" visible true

  gui::set_heatmap Placement GridX 4.0
  gui::set_heatmap Placement GridY 4.0
  gui::set_heatmap Placement Filler 0
  gui::set_heatmap Placement Taps 0
  gui::set_heatmap Placement Alpha 80
  gui::set_heatmap Placement ShowLegend 1
  gui::set_heatmap Placement rebuild
  gui::set_display_controls "Heat Maps/Placement Density" visible true

  dict for {net _} $clk_nets { gui::highlight_net $net 3 }
  dict for {cell _} $clk_cells { gui::highlight_inst $cell 3 }
  dict for {net _} $ring_nets { gui::highlight_net $net 2 }
  dict for {cell _} $ring_cells { gui::highlight_inst $cell 2 }

  # SRAM names
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {[regexp {g_bank\\?\[(\d+)} [$inst getName] -> bank]} {
      set text "staging bank $bank"
    } elseif {[string match *slot_map* [$inst getName]]} {
      set text "slot map"
    } else {
      set text [[$inst getMaster] getName]
    }
    set box [$inst getBBox]
    add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] -anchor center -color white -size 14 $text
  }

  # Caption
  set caption_y [expr {$die_bottom - 3.5}]
  add_label -position [list $die_left [expr {$caption_y + 0.5}]] -anchor "left center" \
    -color magenta -size 13 "clk tree (buffers, clock gates, wires)"
  add_label -position [list [expr {$die_left + 46}] [expr {$caption_y + 0.5}]] \
    -anchor "left center" -color cyan -size 13 "ring_clk tree"
  add_label -position [list [expr {$die_left + 66}] [expr {$caption_y + 0.5}]] \
    -anchor "left center" -color white -size 13 "placement density, 4 um bins"
  add_label -position [list $die_left [expr {$caption_y - 4}]] -anchor "left center" \
    -color gray -size 11 [string map [list $::env(IQR_ROOT)/ ""] $odb]

  save_image -width 1400 -area $area $image
} false

if {![file exists $image]} {
  error "link image: save_image wrote no $image"
}
puts "link image: $image"
