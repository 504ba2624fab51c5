"""Pocono front end reference model."""
