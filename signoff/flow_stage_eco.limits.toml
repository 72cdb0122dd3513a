# flow_stage_eco: the specification's limits, the same as flow_stage's

include = "signoff/flow_stage.limits.toml"
