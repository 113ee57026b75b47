# Bad metal change list

# Resize one inverter, which a metal-only change must refuse
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_inv_1"} {
    break
  }
}
replace_cell [$inst getName] sg13g2_inv_2
