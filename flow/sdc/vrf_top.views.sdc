# Farandole-VRF top level, hand-off views

# functional constraints without drivers or case analysis
set timing_views 1
source flow/sdc/vrf_top.func.sdc
