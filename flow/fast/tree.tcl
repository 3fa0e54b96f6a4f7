# release 4.0's clock tree (the plan, The 1 GHz grade, lever 1): the tree's buffers and the macro
# gates at SLVT together, so that the register leaves and the macro clock pins gain alike and the
# macros do not become the latest sinks; both count within the SLVT share
set clock_buffer BUFx12_ASAP7_75t_SL
set macro_gate_cell ICGx8DC_ASAP7_75t_SL
