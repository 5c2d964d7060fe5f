# Guaviare-TNR sign-off configuration

include = ["signoff/tnr.limits.toml", "signoff/tnr.bumps.toml", "signoff/tnr.common.toml"]
design = "design.json"
patience = 4

# Judge another flow variant or stage with -D variant=NAME or -D stage=NAME
[vars]
variant = "base"
stage = "6_final"

[files]
synth = "build/flow/results/asap7/tnr/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/tnr/$variant/$stage.odb"
gds = "build/flow/results/asap7/tnr/$variant/6_final.gds"
