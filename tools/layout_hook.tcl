# ----------------------------------------------------------------------------
# layout_hook.tcl  Layout tool settings sourced by the later stages
# ----------------------------------------------------------------------------

# laypnr buffers nets into reset pins and SRAM inputs against crosstalk, which
# no limit of the block asks for and which only crowds the channels.
set_signoff_parts -noise_cures 0

# Port buffers stay where the placement put them: sign-off wants a buffer
# between every switching port and the logic, and setup repair would take out
# the ones that gain no time.
set_opt_config -keep_port_buffers 1
