# expect: channels
# says: 10.960 um
# The north-east bank one micron further east, so its channel is 11 um wide.
move [bank_at north-east] 1.0 0
