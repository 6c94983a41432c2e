# TEST-MODE ACTIVITY
# Kept out of tools.mk, whose content every layout stage's stamp holds. Flip-flops start from random values and
# memories from 0, so that no net stays unknown. SIM_ACTIVITY writes $(1) for the nets of instance $(2) from $(3) ns
# on, which the simulator takes in ticks of the benches' 100 fs precision. SIM_DUMP writes every change to $(1).
SIM_KNOWN_START = -initreg random:1 --x-initial 0
SIM_ACTIVITY    = --activity $(1) --activity-scope $(2) --activity-from $$(($(3) * 10000))
SIM_DUMP        = -vcd $(1)
