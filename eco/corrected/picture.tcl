# Picture of the changed partition

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : {}}] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Mark the added unit red, the registers green and the lookup unit cyan
proc draw_change {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Layers/M4" visible true
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [string match "u_regs/u_corrected/*" $name] } {
      gui::highlight_inst $name 4
    } elseif { [string match "u_regs/*" $name] } {
      gui::highlight_inst $name 0
    } elseif { [string match "u_lookup/*" $name] } {
      gui::highlight_inst $name 2
    }
  }
  gui::fit
  save_image -resolution 0.25 $::env(PICTURE_FILE)
}
gui::show draw_change false
