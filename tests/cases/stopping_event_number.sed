# Bad input for the event number wrap check: an event counter that stops at 0xFFFFFF instead of wrapping
s/event_number <= event_number + 24'd1;/event_number <= (\&event_number) ? event_number : event_number + 24'd1;/
