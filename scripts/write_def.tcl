# Stage DEF for checksums

read_db $::env(DEF_DB)
write_def $::env(DEF_OUT)
puts "write_def: [file tail $::env(DEF_DB)] written as $::env(DEF_OUT)"
