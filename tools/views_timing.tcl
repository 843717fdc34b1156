# Router settings for the sessions that write the hand-off views

# Time the inputs of a gate that carry one signal one by one, as the sign-off
# timer does. By default the router times them as switching together, and the
# timing models then ask up to 8.65 ps more of a port than flat sign-off timing
# of the same layout (run 07, rd1_req_valid setup and apb_paddr[0] hold at SS).
set_joint_inputs 0
