# Schedule reference

`step_schedule_before.v` is `rtl/canceller/step_schedule.v` as of commit
3df026e, the last version that registered the rise test (`risen`) at stage C.
Only its first line and the module name (`step_schedule_before`) differ from
that commit. `make schedule-equiv` proves that the present unit drives the
same `mu_shift` in every cycle while `tx_strobe` is never high in two
consecutive cycles.
