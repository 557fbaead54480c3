set plan_pitch 2.16
