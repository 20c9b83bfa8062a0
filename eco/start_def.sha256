b3885dd39465439a4c5f0784184926438016439a687910962508639e9db26681  build/pnr/6_final.def
