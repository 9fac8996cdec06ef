# Run a stage with a block's own settings
#
# The stage scripts source their settings as flow/settings/NAME.tcl. A block with settings of its
# own (make's BLOCK_SETTINGS, a folder) runs each stage through this script, which sources the
# block's NAME.tcl in place of the shared one wherever the block has that file, and then the
# stage script named in FLOW_STAGE_SCRIPT. Blocks without their own settings run the stage
# scripts directly, so their stages' inputs are unchanged.

set ::block_settings_dir $::env(FLOW_BLOCK_SETTINGS)
if {![file isdirectory $::block_settings_dir]} {
    error "block settings: no folder $::block_settings_dir"
}

rename ::source ::block_settings_source
proc ::source {args} {
    set path [lindex $args end]
    if {[regexp {^flow/settings/([^/]+\.tcl)$} $path -> name]
        && [file exists [file join $::block_settings_dir $name]]} {
        set args [lreplace $args end end [file join $::block_settings_dir $name]]
        puts "block settings: $path from [lindex $args end]"
    }
    uplevel 1 [list ::block_settings_source {*}$args]
}

source $::env(FLOW_STAGE_SCRIPT)
