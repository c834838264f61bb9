read_db $::env(ECO_ODB)
write_def $::env(ECO_DEF_EXPORT)
