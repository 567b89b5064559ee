# Inputs of a gate that share one net are timed one by one, as sign-off's timer does. Timed as
# switching together, they moved a lane's address hold from 12.1 to 4.7 ps and its address setup
# from 120.7 to 96.1 ps against sign-off's reading of the same layout.
set_joint_inputs 0
