# Bank timing views, one for each corner
foreach corner $corners {
    read_liberty -corner $corner $::env(BANK_VIEW)_${corner}.lib
}
