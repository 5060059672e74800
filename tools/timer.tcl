# REPORTING SESSIONS
# laypnr times the inputs of a gate that carry one signal as switching
# together, and adds their joint delay and slew. Sign-off times them one by one.
# On the layout of 26ac1c2 that put about 40 ps on each full adder of a
# correlator lane's carry chain, and the final stage read the worst setup at ss
# 43 ps below sign-off's. Sessions whose figures are held to sign-off's time
# the inputs one by one.
set_joint_inputs 0
