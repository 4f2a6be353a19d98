# GDS merge of a routed partition: KLayout in batch mode, running a script
STREAM = klayout -zz -r

# sign-off
SIGNOFF = signoff
