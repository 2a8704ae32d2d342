# Global routes of a level

source $::env(GUIDES_SETUP)
read_db $::env(GUIDES_DB)
write_guides $::env(GUIDES_FILE)
