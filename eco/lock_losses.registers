# Registers of the lock-loss change request, as synthesis names them: the
# new count, and the read data, which gains the count at 0x205
u_port_core.lock_losses[[]*[]]*                new
u_port_core.core_rdata[[][0-9][]]*             changed
u_port_core.core_rdata[[]1[0-5][]]*            changed
