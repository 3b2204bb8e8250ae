# Kept nets of the revision 3 RTL, each as KEPT=NEW: the routed net of
# revision 2 with KEPT's function gives its loads to NEW
u_ingress.mask_hit=u_ingress.repeat_hit
u_dispatch.update_wanted=u_dispatch.update_live
u_dispatch.pending_hit=u_dispatch.busy
u_regs.command_cfg_valid=u_regs.command_ready
u_regs.quiet_counted=u_regs.command_quiet
