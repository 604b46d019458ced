# TIMING VIEWS
# A gate whose inputs carry one signal is timed one input at a time, as sign-off's timer and the chip's timer
# read it. With laypnr's default, inputs switching together, the models came out up to 11.6 ps tighter than
# the block's flat timing (APB input setup at FF).
set_joint_inputs 0
