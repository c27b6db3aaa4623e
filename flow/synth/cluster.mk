# rex_cluster synthesis settings; the engines stay black boxes (hardened block)

CLUSTER_SYNTH_TOP ?= rex_cluster
CLUSTER_SYNTH_BLACKBOXES ?= rex_engine
CLUSTER_SYNTH_CLOCK_PS ?= 1000
CLUSTER_SYNTH_ABC_SCRIPT ?= flow/synth/abc_speed.script
