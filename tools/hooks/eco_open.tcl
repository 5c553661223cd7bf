# ECO SESSION
# The router's incremental session opens before the edits, so that it knows what they change.
follow_edits
