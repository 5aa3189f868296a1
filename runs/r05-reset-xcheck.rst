R14: four-state reset check
===========================

The four-state simulation of the engine from reset (``make xcheck``) holds both
resets for 40 ns with every input at 0 and then samples each control output
for 170 core cycles.

The first run failed with 510 unknown samples::

    XCHECK FAIL axi_arlen is unknown (00000000xxxxxxxx)
    XCHECK FAIL res_last is unknown (000000000000000x)
    XCHECK FAIL res_user_last is unknown (000000000000000x)

Their valid signals were reset, the qualifiers were not. axi_arlen,
res_last and res_user_last now leave reset at 0, and the check passes. The
same run also showed every RTL assertion firing in the first cycles, because
``disable iff (!rst_n)`` does not disable on an unknown reset; the assertions
now disable while their reset is not 1.

Not covered: data outputs (res_data, axi_araddr, apb_prdata), which their
valid signals qualify, and the netlist, which runs in sign-off's gate-level
simulation from random starts.
