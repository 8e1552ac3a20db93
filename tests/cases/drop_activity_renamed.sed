s/activity(u_/activity(x_/
