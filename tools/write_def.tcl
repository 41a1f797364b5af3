# DEF of a flow database, for the tools that cannot read it
read_db $::env(DEF_FROM)
write_def $::env(DEF_TO)
