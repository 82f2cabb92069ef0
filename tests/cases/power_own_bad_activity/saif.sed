/^(carry\\\[/d
