# Schedule reference

`step_schedule_before.v` is `rtl/canceller/step_schedule.v` as of commit
3df026e, the last version that registered the rise test (`risen`) at stage C.
It was taken with `git show 3df026e:rtl/canceller/step_schedule.v`, and only
its first line and the module name (`step_schedule_before`) were changed.
`make schedule-equiv` proves that the present unit drives the same `mu_shift`
in every cycle.
