# the first stage of the register request synchronizer keeps its wire as synthesized
set_dont_touch [get_nets u_register_crossing.u_request_sync.first_stage]
