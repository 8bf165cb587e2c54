# ----------------------------------------------------------------------------
# extraction_trials.tcl    laypnr extraction options tried on one layout
# ----------------------------------------------------------------------------

# TRIAL_DB names the routed database, TRIAL_DIR the folder for the SPEF files;
# TRIAL_NAMES may keep a few of the trials below.
set TECH_DIR    $::env(TECH_DIR)
set RULES       $::env(PLATFORM_DIR)/rcx_patterns.rules
set TRIAL_DIR   $::env(TRIAL_DIR)

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $TRIAL_DIR

read_lef $TECH_DIR/asap7_tech_7layer.lef
foreach file [lsort [glob $TECH_DIR/asap7sc7p5t_*.lef $TECH_DIR/fakeram7_*.lef]] {
  read_lef $file
}
read_db $::env(TRIAL_DB)

# Name, engine version, options
set trials {
  default          main      {}
  model_index_0    main      {}
  threshold_0.1    main      {-coupling_threshold 0.1}
  threshold_0      main      {-coupling_threshold 0}
  exact            main      {-exact}
  context_0        main      {-context_depth 0}
  context_1        main      {-context_depth 1}
  context_2        main      {-context_depth 2}
  context_3        main      {-context_depth 3}
  context_10       main      {-context_depth 10}
  reach_1          main      {-cc_model 1}
  reach_2          main      {-cc_model 2}
  reach_3          main      {-cc_model 3}
  reach_20         main      {-cc_model 20}
  context_1_reach_1  main    {-context_depth 1 -cc_model 1}
  context_1_reach_2  main    {-context_depth 1 -cc_model 2}
  engine_e6c046fa  e6c046fa  {}
  engine_164eeb49  164eeb49  {}
  e6c046fa_context_1          e6c046fa  {-context_depth 1}
  e6c046fa_context_1_reach_1  e6c046fa  {-context_depth 1 -cc_model 1}
  e6c046fa_context_1_reach_2  e6c046fa  {-context_depth 1 -cc_model 2}
}

foreach {name version options} $trials {
  if {[info exists ::env(TRIAL_NAMES)] && $name ni $::env(TRIAL_NAMES)} {
    continue
  }
  set_extraction_version $version
  if {$name eq "model_index_0"} {
    define_process_corner -ext_model_index 0 rules
  }
  extract_parasitics -ext_model_file $RULES {*}$options
  write_spef $TRIAL_DIR/$name.spef
  puts "extraction trial: $name ($version $options) written"
}
set_extraction_version main
