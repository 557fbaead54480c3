set goal $::env(CTS_GOAL_PS)
