# drops the settling time of the LOCK synchronizer
/^lock,/d
