# ----------------------------------------------------------------------------
# spare_use.tcl  Spare cells taken into use by a metal-only change
# ----------------------------------------------------------------------------
# Sourced by the own checks. A spare is in use when one of its pins is on a
# net other than its defaults: an input off its own cluster's ties, an
# output with a load, or a tie whose net reaches beyond its cluster.

# Cluster of a spare instance, spare_NN
proc spare_cluster {name} {
    if {[regexp {^(spare_\d+)_} $name -> cluster]} { return $cluster }
    return ""
}

proc spare_is_tie {inst} {
    string match sg13g2_tie* [[$inst getMaster] getName]
}

# Driver instance of a net, or NULL
proc spare_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# Why a spare instance is in use, or an empty string
proc spare_use_reason {inst} {
    set cluster [spare_cluster [$inst getName]]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [$mterm getName]

        # Outputs: any load, or a tie's load outside its cluster
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {[llength [$net getBTerms]]} { return "$pin drives port [[lindex [$net getBTerms] 0] getName]" }
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} continue
                set load_name [[$load getInst] getName]
                if {![spare_is_tie $inst] || [spare_cluster $load_name] ne $cluster} {
                    return "$pin drives $load_name/[[$load getMTerm] getName]"
                }
            }
            continue
        }

        # Inputs: a tie of the own cluster is the default
        set driver [spare_net_driver $net]
        if {$driver ne "NULL" && [spare_is_tie $driver] && [spare_cluster [$driver getName]] eq $cluster} continue
        if {$driver eq "NULL" && ![llength [$net getBTerms]]} continue
        return "$pin on net [$net getName]"
    }
    return ""
}

# In-use spares of a block as a dict: instance name to reason
proc spares_in_use {block} {
    set used {}
    foreach inst [$block getInsts] {
        if {[spare_cluster [$inst getName]] eq ""} continue
        set reason [spare_use_reason $inst]
        if {$reason ne ""} { dict set used [$inst getName] $reason }
    }
    return $used
}
