# the place-and-route timer's own setting: inputs of a gate that carry one signal timed one at a time
set_joint_inputs 0
