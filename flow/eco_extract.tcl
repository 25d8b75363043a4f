# Names and extraction of the routed chip ahead of the ECO

# The routed database of the base run comes in as this variant's 6_1_fill.odb. Its
# nets are renamed where needed and the database is written back before extraction,
# since extraction drops the router's patches. The extracted parasitics go to
# ECO_SPEF at nominal capacitance; flow/eco.tcl scales them for each corner.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set block [ord::get_db_block]

# Net names apart from cell names
# Yosys refuses a netlist in which a net bears a cell's name, and the fanout trees of
# release 1.2 name each buffer and its output net alike. A SPEF reader also takes
# "NAME:NODE" of such a net for a pin of the cell. Each such net takes a suffix.
if { [info exists ::env(ECO_RENAME_NETS)] } {
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if { [$block findInst $name] eq "NULL" } {
      continue
    }
    if { [$block findNet ${name}_net] ne "NULL" } {
      utl::error FLW 321 "Net $name shares a cell's name, and ${name}_net exists."
    }
    $net rename ${name}_net
    incr renamed
  }
  utl::info FLW 320 "$renamed nets renamed apart from cells of the same name."
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# The flow's extraction rules, as in its final report and in sign-off
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
