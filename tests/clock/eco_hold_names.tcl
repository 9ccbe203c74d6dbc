# ============================================================================
# eco_hold_names.tcl    hold buffers renamed as the ECO stage names them
# ============================================================================

# The copy holds every buffer of hold repair under the ECO stage's prefix
# (eco_hold), so that the clock report must count them by that name alone.
read_db $::env(CLOCK_DB)

set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^hold[0-9]+$} $name] && [[$inst getMaster] getType] eq "CORE"} {
        $inst rename eco_$name
        incr renamed
    }
}
if {$renamed == 0} {
    error "eco_hold_names: no hold buffer in $::env(CLOCK_DB)"
}
puts "eco_hold_names: $renamed hold buffers renamed to eco_hold*"
write_db $::env(CLOCK_COPY)
