# Synthesis of the spare-cell base: the release's script with ECO anchors kept as nets
# Each lane's pass bit and each bit of the register read value stay single nets that all
# their readers take, so that a later change of function there is a reconnection.
rename synthesize release_synthesize
proc synthesize {args} {
    set_dont_touch [get_nets {u_depth/u_test/pass[*] u_regs/read_value[*]}]
    release_synthesize {*}$args
}
source [file join [file dirname [info script]] synth.tcl]
