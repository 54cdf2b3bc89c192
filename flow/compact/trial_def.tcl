# DEF of a saved stage, for pictures of a trial
read_db $::env(TRIAL_ODB)
write_def $::env(TRIAL_DEF)
