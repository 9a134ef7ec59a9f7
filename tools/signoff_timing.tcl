# Gate inputs that carry one signal are timed one by one, as the sign-off timer times them
set_joint_inputs 0
