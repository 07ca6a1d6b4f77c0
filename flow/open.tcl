set platform $env(PLATFORM_DIR)
set results $env(FLOW_RESULTS)
source $env(FLOW_SETTINGS)
source $env(LAYOUT_HOOKS)
# a trial run may override settings without changing the committed ones
if {[info exists env(FLOW_OVERRIDES)]} {
    source $env(FLOW_OVERRIDES)
}
set_thread_count $threads

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$bank_master.lef
read_lef $platform/lef/$queue_master.lef
foreach lib $env(CELL_LIBS) {
    read_liberty $lib
}
read_liberty $platform/lib/NLDM/$bank_master.lib
read_liberty $platform/lib/NLDM/$queue_master.lib
set_dont_use $dont_use
