# The technology LEF gives the cuts no resistance, which left the clock trunk's hold paths up to 19 ps longer in
# the stage's extraction than in sign-off's (top, route-18 at FF). These are ASAP7's via resistances in ohms.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
