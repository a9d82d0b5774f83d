# Hand-off views of the final design

source $::env(SCRIPTS_DIR)/load.tcl

set start [clock seconds]
set step $::env(COWES_VIEWS_STEP)
set views $::env(COWES_VIEWS_DIR)
set design $::env(DESIGN_NAME)

# Read the libraries of this session's corners and the final database
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(COWES_VIEWS_DATABASE)

switch $step {
  layout {
    # Write the abstract with every used layer blocked over the die
    write_abstract_lef -bloat_occupied_layers $views/$design.lef

    # Write the netlist without fill, taps and decaps, then the LVS netlist
    # with them and with the supply connections
    set physical [lsort -unique [concat [find_physical_only_masters] $::env(FILL_CELLS) $::env(TAP_CELL_NAME)]]
    puts "views: [llength $physical] physical masters left out of $design.v"
    write_verilog -remove_cells $physical $views/$design.v
    write_verilog -include_pwr_gnd $views/${design}_lvs.v

    # Extract with the kit's rules. They hold one model, which the flow
    # reads at every timing corner.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $views/$design.spef
  }

  model {
    read_spef $views/$design.spef
    read_sdc $::env(COWES_VIEWS_SDC)
    source $::env(LAYER_PARASITICS_FILE)
    set_propagated_clock [all_clocks]

    # Leave the source latency out, since the model would carry it
    set_clock_latency -source 0 [all_clocks]

    set library $::env(COWES_VIEWS_OUTPUT)
    write_timing_model -scene $::env(CORNERS) -library_name [file rootname [file tail $library]] \
      -cell_name $design $library
  }

  mode {
    read_spef $views/$design.spef

    # The mode's port budgets count from the mean arrival of the built tree.
    set ::clock_tree_built 1
    read_sdc $::env(COWES_VIEWS_SDC)
    source $::env(LAYER_PARASITICS_FILE)
    set_propagated_clock [all_clocks]
    write_sdc $::env(COWES_VIEWS_OUTPUT)
  }

  default {
    error "views: unknown step $step"
  }
}

puts "views: $step done in [expr {[clock seconds] - $start}] s"
