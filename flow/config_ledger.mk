# LEDGER ECO

# New cells take the place of fill within this distance of the charge register, in um. Kept apart
# from the ECO's rules, so that a change of those does not rerun the router.
export LEDGER_REACH := 10
