# basilisk adds lockup latches where a chain changes clock or edge
[[allow]]
what = "latch"
names = ["bsk_lockup_*"]
reason = "lockup latches between edge classes on a scan chain"
