# The layout tool's own timer settings, sourced by a layout or check session
# whose settings ask for them (inputs_one_by_one in flow/phmm_engine/setup.tcl,
# CHECK_INPUTS_ONE_BY_ONE in checks/checks.mk). Only this file names the
# tool's own commands; the flow calls the procedures below.

# The router's timer times the inputs of a gate that carry one signal (one net
# on two pins) as switching together, and adds a delay for it ("Inputs that
# switch together" in report_dcalc); sign-off's timer times them one by one.
# set_joint_inputs 0 times them one by one (help set_joint_inputs).
proc timer_inputs_one_by_one {} {
  set_joint_inputs 0
}
