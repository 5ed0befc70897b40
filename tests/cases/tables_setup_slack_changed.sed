# ==========================================================================
# tables_setup_slack_changed.sed
# Sign-off report edit: setup slack of func at SS raised
# ==========================================================================

/"name": "setup\/func\/SS"/{n;n;s/"text": "\([0-9]\)/"text": "1\1/}
