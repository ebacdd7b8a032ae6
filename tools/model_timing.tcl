# TIMER SETTINGS OF THE HAND-OFF MODELS
# Each arc is timed alone, as the sign-off and the model check time it. With joint inputs on, the early arc of the
# axi_wstrb[2] write mux (strobe and complement on A1 and B1) was 25 ps short at ss on release 3.0's layout.
set_joint_inputs 0
