# Clock nets above the leaves at double width and spacing. The rule is set after global
# routing: with it there, the router dropped it net by net to cut its overflow (GRT-0273)
# and restarted its iterations each time.
create_ndr -name clock_double -width {Metal2:Metal5 *2} -spacing {Metal2:Metal5 *2}
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ([$master getType] eq "BLOCK" || [string match sg13g2_*df* [$master getName]])} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        assign_ndr -ndr clock_double -net [$net getName]
        incr trunk_nets
    }
}
utl::info FLW 915 "detailed route: $trunk_nets clock nets above the leaves on double width and spacing"

# Decap cells break M1.b on this kit, so the rows get plain fill only.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
