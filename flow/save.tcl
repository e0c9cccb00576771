file mkdir $::env(OUT)
write_def $::env(OUT)/$level.def
