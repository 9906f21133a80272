# Trials of the place-and-route tool

# Open a trial, whose edits and wiring a later call takes back
proc layout_trial_begin {} {
  begin_trial
}

# Take back all that was done since the trial opened
proc layout_trial_undo {} {
  end_trial -undo
}
