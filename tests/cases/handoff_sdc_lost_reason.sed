# Drop the written reason of the crossing exceptions
/^# The clocks are asynchronous/,/^# word arrives within one cycle/d
