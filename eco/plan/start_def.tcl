# Start layout as DEF

read_db $::env(ECO_START)
write_def $::env(ECO_PLAN_DEF)
