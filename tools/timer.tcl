# Router timer settings

# Time a gate's inputs that carry one signal one by one, as sign-off does
set_joint_inputs 0
