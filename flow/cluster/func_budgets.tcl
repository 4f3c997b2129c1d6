# The functional setup budget of the core clock's ports, carried into a capture session of the flow.
#
# A hold cell that capture's repair puts on a path from a functional port is also on that path in func, where
# the port leaves far less of the period inside: verdict_ready leaves 551 ps of 1111 in func and 2800 of 4000
# in capture. Hold repair never spends setup below its margin, but in capture it sees capture's setup only.
# So, in the flow's capture sessions and in no sign-off SDC, each core-clock port that func constrains gets
# the setup delay that leaves the same time inside as func does:
#
#   delay = period(capture) - setup uncertainty(capture) - (period(func) - setup uncertainty(func) - delay(func))
#
# Both modes count a port's delay from the mean arrival of their clock over the same tree below the clock
# muxes, and derate alike, so the capture session then reads about func's setup on these paths, and the
# repair gives its delay to the loads that can take it. The APB ports leave more inside in func (5.5 ns)
# than capture's own constraints do, and keep them.
#
# The figures are read from the two SDC files; a file that gives none of them stops the session.

proc func_budget_read {file} {
    set fh [open $file]
    set text [read $fh]
    close $fh
    # a command that runs over several lines is read as one line
    set text [string map [list "\\\n" " "] $text]
    return $text
}

proc func_budget_clock {text clock what} {
    if {![regexp "create_clock -name $clock -period (\[0-9.\]+)" $text -> period]} {
        utl::error FLW 1160 "functional port budgets: no period of $clock in $what"
    }
    if {![regexp "set_clock_uncertainty -setup (\[0-9.\]+) \\\[get_clocks $clock\\\]" $text -> uncertainty]} {
        utl::error FLW 1161 "functional port budgets: no setup uncertainty of $clock in $what"
    }
    return [list $period $uncertainty]
}

# Applies the budgets in a session whose mode SDC has been read, its clock named mode_clock and its port
# reference in the list reference (the arguments of set_input_delay before the value). Returns the number
# of ports changed.
proc apply_func_port_budgets {func_sdc mode_sdc mode_clock reference} {
    set func [func_budget_read $func_sdc]
    set mode [func_budget_read $mode_sdc]
    lassign [func_budget_clock $func core_clk $func_sdc] func_period func_uncertainty
    lassign [func_budget_clock $mode $mode_clock $mode_sdc] mode_period mode_uncertainty
    set changed 0
    # the ports named in a list or by one name; those chosen by a script (resets, scan ports) keep the mode's
    set pattern {set_(input|output)_delay \{\*\}\$core_outside -max ([0-9.]+) \[get_ports (?:\{([^\}]+)\}|([A-Za-z_0-9]+))\]}
    foreach {-> direction delay listed single} [regexp -all -inline $pattern $func] {
        set ports [string trim "$listed $single"]
        set inside [expr {$func_period - $func_uncertainty - $delay}]
        set budget [expr {$mode_period - $mode_uncertainty - $inside}]
        set objects [get_ports $ports]
        set_${direction}_delay {*}$reference -max $budget $objects
        utl::info FLW 1162 [format "functional port budget in this session: %s delay %.1f ps on %s (%d ports), %.1f ps inside as in func" \
            $direction $budget $ports [llength $objects] $inside]
        incr changed [llength $objects]
    }
    if {$changed == 0} {
        utl::error FLW 1163 "functional port budgets: $func_sdc gives no core-clock port delay"
    }
    return $changed
}
